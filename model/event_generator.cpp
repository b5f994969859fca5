#include "event_generator.h"

#include <algorithm>
#include <cmath>

namespace tmb {

namespace {

constexpr int physical_pads = 192;
constexpr int max_tracks_per_crossing = 8;
constexpr int decode_delay = 2;   // a triad decodes with its third bit

}  // namespace

EventGenerator::EventGenerator(uint64_t seed, const GeneratorConfig& config)
    : config_(config), random_(seed), bx_(config.first_bx % crossings_per_orbit)
{
}

void EventGenerator::add_track(double position, double slope, uint8_t late_mask)
{
    planned_.push_back({position, slope, true, late_mask});
}

TrackTruth* EventGenerator::pending(int64_t track_id)
{
    for (TrackTruth& truth : pending_truth_)
        if (static_cast<int64_t>(truth.id) == track_id)
            return &truth;
    return nullptr;
}

void EventGenerator::start_track(const PlannedTrack& plan)
{
    TrackTruth truth;
    truth.id = next_id_++;
    truth.position = plan.position;
    truth.slope = plan.slope;
    truth.key = static_cast<int>(std::floor(plan.position));
    truth.decode_crossing = crossing_ + decode_delay;
    pending_truth_.push_back(truth);
    ++counters_.tracks;

    // Cathode layers
    for (int layer = 0; layer < cathode_layers; ++layer) {
        bool efficient = random_.chance(config_.layer_efficiency);
        double x = plan.position + plan.slope * (layer - key_layer) + config_.scattering * random_.gaussian();
        bool late = plan.explicit_late ? ((plan.late_mask >> layer) & 1) : random_.chance(config_.late_fraction);
        int half_strip = static_cast<int>(std::floor(x));
        if (!efficient || half_strip < 0 || half_strip >= half_strips)
            continue;

        PendingHit hit{layer, half_strip, static_cast<int64_t>(truth.id)};
        if (late)
            late_hits_.push_back(hit);
        else
            start_triad(hit);
    }

    // GEM clusters, sent with the crossing in which the on-time triads decode
    for (int gem_layer = 0; gem_layer < 2; ++gem_layer) {
        bool efficient = random_.chance(config_.gem_efficiency);
        double x = plan.position + plan.slope * gem_effective_layer + config_.scattering * random_.gaussian();
        int pad = static_cast<int>(std::floor(x * physical_pads / half_strips));
        unsigned partition = static_cast<unsigned>(random_.below(8));
        unsigned size = static_cast<unsigned>(random_.below(2));
        if (!efficient || pad < 0 || pad >= physical_pads)
            continue;
        pending_gem_.push_back({truth.decode_crossing, gem_layer, encode_gem_cluster(partition, pad, size)});
        pending(truth.id)->gem_layers |= 1 << gem_layer;
    }
}

void EventGenerator::start_triad(const PendingHit& hit)
{
    Stream& stream = streams_[hit.half_strip / 4][hit.layer];
    if (stream.remaining > 0) {
        ++counters_.hits_lost_busy;
        return;
    }

    stream.remaining = 3;
    stream.bits = {1, static_cast<uint8_t>((hit.half_strip >> 1) & 1), static_cast<uint8_t>(hit.half_strip & 1)};
    if (hit.track_id < 0)
        return;

    TrackTruth* truth = pending(hit.track_id);
    truth->layers |= 1 << hit.layer;
    if (crossing_ + decode_delay != truth->decode_crossing)
        truth->late |= 1 << hit.layer;
}

GeneratedCrossing EventGenerator::next()
{
    GeneratedCrossing out;
    out.crossing = crossing_;
    out.bx = bx_;

    // Late layers of the previous crossing's tracks go first
    std::vector<PendingHit> late = std::move(late_hits_);
    late_hits_.clear();
    for (const PendingHit& hit : late)
        start_triad(hit);

    // New tracks
    std::vector<PlannedTrack> plans = std::move(planned_);
    planned_.clear();
    if (config_.track_period > 0) {
        if (crossing_ % config_.track_period == 0)
            plans.push_back({random_.between(config_.position_min, config_.position_max),
                             random_.between(config_.slope_min, config_.slope_max), false, 0});
    } else if (config_.track_rate > 0.0) {
        double chance = std::min(1.0, config_.track_rate / max_tracks_per_crossing);
        for (int i = 0; i < max_tracks_per_crossing; ++i)
            if (random_.chance(chance))
                plans.push_back({random_.between(config_.position_min, config_.position_max),
                                 random_.between(config_.slope_min, config_.slope_max), false, 0});
    }
    for (const PlannedTrack& plan : plans)
        start_track(plan);

    // Background hits
    double hit_chance = config_.background_density / half_strips;
    if (hit_chance > 0.0) {
        for (int layer = 0; layer < cathode_layers; ++layer) {
            for (int h = 0; h < half_strips; ++h) {
                if (random_.chance(hit_chance)) {
                    ++counters_.background_hits;
                    start_triad({layer, h, -1});
                }
            }
        }
    }

    // Lane words
    for (int lane = 0; lane < lane_count; ++lane) {
        unsigned triad = 0;
        for (int layer = 0; layer < cathode_layers; ++layer) {
            Stream& stream = streams_[lane][layer];
            if (stream.remaining == 0)
                continue;
            triad |= static_cast<unsigned>(stream.bits[3 - stream.remaining]) << layer;
            --stream.remaining;
        }
        out.lane_words[lane] = encode_lane_word(bx_ & 3, triad);
    }

    // GEM slots
    std::array<std::vector<uint16_t>, 2> clusters;
    for (const PendingGem& gem : pending_gem_)
        if (gem.crossing == crossing_)
            clusters[gem.gem_layer].push_back(gem.cluster);
    pending_gem_.erase(std::remove_if(pending_gem_.begin(), pending_gem_.end(),
                                      [&](const PendingGem& gem) { return gem.crossing <= crossing_; }),
                       pending_gem_.end());
    double cluster_chance = config_.gem_background / max_tracks_per_crossing;
    for (int gem_layer = 0; gem_layer < 2; ++gem_layer) {
        for (int i = 0; i < max_tracks_per_crossing; ++i) {
            if (cluster_chance > 0.0 && random_.chance(cluster_chance))
                clusters[gem_layer].push_back(encode_gem_cluster(static_cast<unsigned>(random_.below(8)),
                                                                 static_cast<unsigned>(random_.below(physical_pads)),
                                                                 0));
        }
        for (int slot = 0; slot < 4; ++slot) {
            size_t index = static_cast<size_t>(slot);
            out.gem_slots[4 * gem_layer + slot] =
                index < clusters[gem_layer].size() ? clusters[gem_layer][index] : encode_gem_empty(bx_ & 0x3F);
        }
        if (clusters[gem_layer].size() > 4)
            counters_.gem_clusters_lost += clusters[gem_layer].size() - 4;
    }

    // Truth of the tracks that decode now
    for (const TrackTruth& truth : pending_truth_)
        if (truth.decode_crossing == crossing_)
            out.tracks.push_back(truth);
    pending_truth_.erase(std::remove_if(pending_truth_.begin(), pending_truth_.end(),
                                        [&](const TrackTruth& truth) { return truth.decode_crossing <= crossing_; }),
                         pending_truth_.end());

    ++crossing_;
    bx_ = (bx_ + 1) % crossings_per_orbit;
    return out;
}

CrossingInput EventGenerator::crossing_input(const GeneratedCrossing& crossing)
{
    CrossingInput input;
    input.lane_words = crossing.lane_words;
    input.lane_used = 0xFFFFFFFFu;
    input.gem_slots = crossing.gem_slots;
    input.gem_used = true;
    return input;
}

}  // namespace tmb
